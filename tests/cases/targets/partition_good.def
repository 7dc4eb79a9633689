# -----------------------------------------------------------------------------
# partition_good.def : partition near the utilization target, one hold buffer
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN botda_fiber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;

COMPONENTS 10 ;
    - u_sram sram + FIXED ( 0 10000 ) N ;
    - u_logic_0 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - u_logic_1 sg13g2_dlygate4sd3_1 + PLACED ( 8000 0 ) N ;
    - u_logic_2 sg13g2_dlygate4sd3_1 + PLACED ( 16000 0 ) N ;
    - u_logic_3 sg13g2_dlygate4sd3_1 + PLACED ( 0 3780 ) N ;
    - u_logic_4 sg13g2_dlygate4sd3_1 + PLACED ( 8000 3780 ) N ;
    - u_logic_5 sg13g2_dlygate4sd3_1 + PLACED ( 16000 3780 ) N ;
    - u_logic_6 sg13g2_dlygate4sd3_1 + PLACED ( 0 7560 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 24000 0 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
END DESIGN
