# -----------------------------------------------------------------------------
# top_bad.def : channels too wide and overlapping
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN botda ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 100000 ) ;

COMPONENTS 4 ;
    - u_fiber0 botda_fiber + FIXED ( 10000 10000 ) FN ;
    - u_fiber1 botda_fiber + FIXED ( 170000 10000 ) FN ;
    - u_fiber2 botda_fiber + FIXED ( 350000 10000 ) N ;
    - u_fiber3 botda_fiber + FIXED ( 440000 10000 ) N ;
END COMPONENTS
END DESIGN
