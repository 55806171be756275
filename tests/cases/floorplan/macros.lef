MACRO pmod_lane
  CLASS BLOCK ;
  SIZE 62.0 BY 106.0 ;
END pmod_lane

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
END fakeram_256x64

MACRO fakeram7_256x32
  CLASS BLOCK ;
  SIZE 8.36 BY 42.0 ;
END fakeram7_256x32

