# ==============================================================================
# floorplan_abutting_east.def : east SRAM columns abutting, for the floorplan check
# ==============================================================================
# The outer coefficient SRAMs face the inner ones with no channel between, as
# in the failing case of the design review. One chain of eight is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xei ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171072 123390 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3088 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3088 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 47760 60000 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 120960 N DO 3088 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_tx1.u_macro fakeram_256x64 + FIXED ( 2160 62304 ) FN ;
    - u_rx1.u_macro fakeram_256x64 + FIXED ( 2160 18144 ) FN ;
    - u_tx0.u_macro fakeram_256x64 + FIXED ( 28880 62304 ) FN ;
    - u_rx0.u_macro fakeram_256x64 + FIXED ( 28880 18144 ) FN ;
    - u_coef0.u_macro fakeram_256x64 + FIXED ( 135472 62304 ) N ;
    - u_coef1.u_macro fakeram_256x64 + FIXED ( 135472 18144 ) N ;
    - u_coef2.u_macro fakeram_256x64 + FIXED ( 152192 62304 ) N ;
    - u_coef3.u_macro fakeram_256x64 + FIXED ( 152192 18144 ) N ;
    - u_pass_sequencer.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 80000 100000 ) N ;
    - u_pass_sequencer.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 82000 100000 ) N ;
    - u_lane_cluster.lane\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 84000 100000 ) N ;
    - u_normalizer.gate.u_cell ICGx2_ASAP7_75t_L + PLACED ( 86000 100000 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 88000 100000 ) N ;
END COMPONENTS
PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4048 35 ) N ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 60000 ) N ;
    - seed_valid + NET seed_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 171037 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 14028 35 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 10092 35 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 11052 35 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -59000 ) ( 800 59000 )
        + FIXED ( 7160 61695 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -59000 ) ( 800 59000 )
        + FIXED ( 17160 61695 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 18880 18144 ) ( 28880 104304 ) ;
    - PLACEMENT RECT ( 152192 18144 ) ( 152192 104280 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 2160 7160 ) ( 168912 7160 )
      NEW M9 1600 + SHAPE STRIPE ( 7160 2160 ) ( 7160 121230 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2160 17160 ) ( 168912 17160 )
      NEW M9 1600 + SHAPE STRIPE ( 17160 2160 ) ( 17160 121230 ) ;
END SPECIALNETS
NETS 6 ;
    - scan_en ( PIN scan_en ) ( u_pass_sequencer.state\[0\]$_DFF_P_ SE ) ( u_pass_sequencer.state\[1\]$_DFF_P_ SE )
      ( u_lane_cluster.lane\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - tied ( tie_0 L ) ( u_normalizer.gate.u_cell SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pass_sequencer.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - link_0 ( u_pass_sequencer.state\[0\]$_DFF_P_ QN ) ( u_pass_sequencer.state\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - link_1 ( u_pass_sequencer.state\[1\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - lane_out ( u_lane_cluster.lane\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
