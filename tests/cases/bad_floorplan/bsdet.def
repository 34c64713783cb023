# Placed block that breaks the floorplan targets
# The die is 3:2, u_chan0 is turned R180, columns A and B stand in the
# wrong order, u_gram0 and u_gram1 sit side by side instead of stacked, a
# buffer sits inside a halo, beam_tdata[1] is on the east edge, beam_tvalid
# is above the strip line, load_data[1] comes before load_data[0], det_tlast
# is off the track grid, and the supply pins are on M6.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsdet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5475 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 197570 FS DO 5475 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 4166 STEP 48 LAYER M4 ;
TRACKS X 12 DO 6250 STEP 48 LAYER M5 ;
COMPONENTS 7 ;
    - u_chan_store.u_chan0.u_macro fakeram7_256x256 + FIXED ( 120000 2160 ) S ;
    - u_chan_store.u_chan1.u_macro fakeram7_256x256 + FIXED ( 30000 2160 ) N ;
    - u_search.u_gram0.u_macro fakeram7_64x256 + FIXED ( 180000 50016 ) FN ;
    - u_search.u_gram1.u_macro fakeram7_64x256 + FIXED ( 220000 50016 ) FN ;
    - u_ingest.u_ibuf0.u_macro fakeregfile_128x64 + FIXED ( 2160 80016 ) FN ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 64000 20000 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 280000 100000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -100000 -144 ) ( 100000 144 )
        + FIXED ( 150000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -100000 -144 ) ( 100000 144 )
        + FIXED ( 150000 52700 ) N ;
    - beam_tdata[0] + NET beam_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10092 ) N ;
    - beam_tdata[1] + NET beam_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 299958 10092 ) N ;
    - beam_tvalid + NET beam_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 195036 ) N ;
    - load_data[0] + NET load_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90012 199958 ) N ;
    - load_data[1] + NET load_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80028 199958 ) N ;
    - det_tlast + NET det_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 299958 100030 ) N ;
END PINS
END DESIGN
