VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO cordoba_mqa
  SIZE 440 BY 293.5 ;
  OBS
    LAYER M7 ;
      RECT 10.000 0.000 10.100 293.500 ;
      RECT 68.000 100.000 68.100 120.000 ;
  END
END cordoba_mqa
END LIBRARY
