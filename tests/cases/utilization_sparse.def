# ==============================================================================
# utilization_sparse.def : one SRAM and four cells, for the utilization check
# ==============================================================================
# The core is 60 x 60 um with one SRAM flush with its west edge, so the cells
# fill well under 1% of what is left beside the SRAM and its halo.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xei ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 64320 ) ;
ROW ROW_0 asap7sc7p5t 20880 2160 N DO 764 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 20880 2430 FS DO 764 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 61890 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - sram_0 fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 20880 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 21096 2160 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 21420 2160 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 21744 2430 ) FS ;
    - buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 2160 61890 ) N ;
END COMPONENTS
END DESIGN
