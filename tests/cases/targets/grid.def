# -----------------------------------------------------------------------------
# grid.def : one rail, one strap and the via between
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN botda_fiber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via1_2 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 1000 ) ( 20000 1000 )
      NEW Metal2 1000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 1000 ) via1_2 ;
END SPECIALNETS
END DESIGN
