# -----------------------------------------------------------------------------
# partition_bad.def : partition over the utilization target, mostly hold buffers
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN botda_fiber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;

COMPONENTS 13 ;
    - u_sram sram + FIXED ( 0 10000 ) N ;
    - u_logic_0 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 8000 0 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 16000 0 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 0 3780 ) N ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 8000 3780 ) N ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 16000 3780 ) N ;
    - hold6 sg13g2_dlygate4sd3_1 + PLACED ( 0 7560 ) N ;
    - hold7 sg13g2_dlygate4sd3_1 + PLACED ( 8000 7560 ) N ;
    - hold8 sg13g2_dlygate4sd3_1 + PLACED ( 16000 7560 ) N ;
    - hold9 sg13g2_dlygate4sd3_1 + PLACED ( 0 11340 ) N ;
    - hold10 sg13g2_dlygate4sd3_1 + PLACED ( 8000 11340 ) N ;
    - hold11 sg13g2_dlygate4sd3_1 + PLACED ( 16000 11340 ) N ;
END COMPONENTS
END DESIGN
