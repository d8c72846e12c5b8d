tb/egr_tb_pkg.sv
tb/egr_tb_ahb.sv
tb/egr_tb_dram.sv
tb/egr_tb_scoreboard.sv
tb/egr_tb.sv
