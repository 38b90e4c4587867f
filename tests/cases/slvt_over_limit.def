# ==============================================================================
# slvt_over_limit.def : four cells, two of them SLVT, for the SLVT share check
# ==============================================================================
# Half the standard cells are SLVT, above the 32% limit. The tap and the fill
# cell are left out of the count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xei ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 2268 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2592 1080 ) N ;
END COMPONENTS
END DESIGN
