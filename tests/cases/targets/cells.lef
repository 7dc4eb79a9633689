# -----------------------------------------------------------------------------
# cells.lef : layers and cells of the target check cases
# -----------------------------------------------------------------------------
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.20 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal2

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
END sg13g2_buf_1

MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 7.68 BY 3.78 ;
END sg13g2_dlygate4sd3_1

MACRO sg13g2_fill_8
  CLASS CORE SPACER ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_fill_8

MACRO sram
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END sram

MACRO botda_fiber
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
END botda_fiber

END LIBRARY
