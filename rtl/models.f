rtl/models/ICGx2_ASAP7_75t_R.v
rtl/models/fakeram_256x64.v
rtl/models/fakeregfile_64x64.v
