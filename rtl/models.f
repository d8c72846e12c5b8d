rtl/models/fakeregfile_128x64.sv
rtl/models/fakeregfile_64x64.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_32x46.sv
