# Placed layout that breaks the floorplan rules on purpose: bank 2 of half 0
# faces away from its channel, the weight RAM is mirrored and off the corner,
# a cell stands in a keep-out, res_tdata[0] is on the west edge and no scan
# chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN douz_gme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 308448 238410 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5632 BY 1 STEP 54 0 ;
ROW ROW_866 asap7sc7p5t 2160 235980 FS DO 734 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_field_buf.g_half\[0\].g_bank\[0\].u_ram.u_macro fakeram7_2048x39 + FIXED ( 42336 69648 ) FN ;
    - u_field_buf.g_half\[1\].g_bank\[0\].u_ram.u_macro fakeram7_2048x39 + FIXED ( 74682 69648 ) N ;
    - u_field_buf.g_half\[0\].g_bank\[1\].u_ram.u_macro fakeram7_2048x39 + FIXED ( 95040 69648 ) FN ;
    - u_field_buf.g_half\[1\].g_bank\[1\].u_ram.u_macro fakeram7_2048x39 + FIXED ( 127386 69648 ) N ;
    - u_field_buf.g_half\[0\].g_bank\[2\].u_ram.u_macro fakeram7_2048x39 + FIXED ( 147744 69648 ) N ;
    - u_field_buf.g_half\[1\].g_bank\[2\].u_ram.u_macro fakeram7_2048x39 + FIXED ( 180090 69648 ) N ;
    - u_field_buf.g_half\[0\].g_bank\[3\].u_ram.u_macro fakeram7_2048x39 + FIXED ( 200448 69648 ) FN ;
    - u_field_buf.g_half\[1\].g_bank\[3\].u_ram.u_macro fakeram7_2048x39 + FIXED ( 232794 69648 ) N ;
    - u_weight_map.u_ram.u_macro fakeram7_256x256 + FIXED ( 260000 152208 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - u_vec_in.beat_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 63000 100000 ) N ;
    - u_cfg_regs.file_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - g_1 BUFx2_ASAP7_75t_L + PLACED ( 30000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -117054 ) ( 800 117054 )
        + FIXED ( 291660 119205 ) N ;
    - vec_tvalid + NET vec_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 200000 ) E ;
    - res_tdata[0] + NET res_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 100000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 12 ) N ;
END PINS
NETS 3 ;
    - vec_tvalid ( PIN vec_tvalid ) ( u_vec_in.beat_reg\[0\] D ) ;
    - res_tdata[0] ( PIN res_tdata[0] ) ( g_1 Y ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
