# release 3.0's spares: release 2.2's plan, placed after the clock tree on free sites and saved as a stage of
# their own, held fixed through the repair and legalization that follow; fill comes at the end of the flow
set spare_stage 6_spares
set spare_status FIRM
set spare_fill 0
set spare_control_column_end 61.992
