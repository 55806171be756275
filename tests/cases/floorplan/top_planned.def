VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 258000 160110 ) ;
COMPONENTS 14 ;
    - u_lane0 pmod_lane + FIXED ( 2000 51410 ) N ;
    - u_table_port0.u_am.u_macro fakeram7_256x32 + FIXED ( 55640 6410 ) N ;
    - u_table_port0.u_lin.u_macro fakeram_256x64 + FIXED ( 28920 6410 ) FN ;
    - u_capture0.u_macro fakeram_256x64 + FIXED ( 10200 6410 ) N ;
    - u_lane1 pmod_lane + FIXED ( 66000 51410 ) N ;
    - u_table_port1.u_am.u_macro fakeram7_256x32 + FIXED ( 119640 6410 ) N ;
    - u_table_port1.u_lin.u_macro fakeram_256x64 + FIXED ( 92920 6410 ) FN ;
    - u_capture1.u_macro fakeram_256x64 + FIXED ( 74200 6410 ) N ;
    - u_lane2 pmod_lane + FIXED ( 130000 51410 ) N ;
    - u_table_port2.u_am.u_macro fakeram7_256x32 + FIXED ( 183640 6410 ) N ;
    - u_table_port2.u_lin.u_macro fakeram_256x64 + FIXED ( 156920 6410 ) FN ;
    - u_lane3 pmod_lane + FIXED ( 194000 51410 ) N ;
    - u_table_port3.u_am.u_macro fakeram7_256x32 + FIXED ( 247640 6410 ) N ;
    - u_table_port3.u_lin.u_macro fakeram_256x64 + FIXED ( 220920 6410 ) FN ;
END COMPONENTS
PINS 5 ;
    - lane_clk0 + NET lane_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 29500 160110 ) N ;
    - slice0_code[0] + NET slice0_code[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 33000 160110 ) N ;
    - dfe_data[0] + NET dfe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 22000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 129000 0 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -144 ) ( 12 144 ) + PLACED ( 0 8410 ) N ;
END PINS
BLOCKAGES 38 ;
    - PLACEMENT RECT ( 0 51410 ) ( 2000 157410 ) ;
    - PLACEMENT RECT ( 64000 51410 ) ( 66000 157410 ) ;
    - PLACEMENT RECT ( 55640 4410 ) ( 64000 6410 ) ;
    - PLACEMENT RECT ( 55640 48410 ) ( 64000 50410 ) ;
    - PLACEMENT RECT ( 64000 4410 ) ( 66000 50410 ) ;
    - PLACEMENT RECT ( 28920 4410 ) ( 45640 6410 ) ;
    - PLACEMENT RECT ( 28920 48410 ) ( 45640 50410 ) ;
    - PLACEMENT RECT ( 26920 4410 ) ( 28920 50410 ) ;
    - PLACEMENT RECT ( 10200 4410 ) ( 26920 6410 ) ;
    - PLACEMENT RECT ( 10200 48410 ) ( 26920 50410 ) ;
    - PLACEMENT RECT ( 26920 4410 ) ( 28920 50410 ) ;
    - PLACEMENT RECT ( 64000 51410 ) ( 66000 157410 ) ;
    - PLACEMENT RECT ( 128000 51410 ) ( 130000 157410 ) ;
    - PLACEMENT RECT ( 119640 4410 ) ( 128000 6410 ) ;
    - PLACEMENT RECT ( 119640 48410 ) ( 128000 50410 ) ;
    - PLACEMENT RECT ( 128000 4410 ) ( 130000 50410 ) ;
    - PLACEMENT RECT ( 92920 4410 ) ( 109640 6410 ) ;
    - PLACEMENT RECT ( 92920 48410 ) ( 109640 50410 ) ;
    - PLACEMENT RECT ( 90920 4410 ) ( 92920 50410 ) ;
    - PLACEMENT RECT ( 74200 4410 ) ( 90920 6410 ) ;
    - PLACEMENT RECT ( 74200 48410 ) ( 90920 50410 ) ;
    - PLACEMENT RECT ( 90920 4410 ) ( 92920 50410 ) ;
    - PLACEMENT RECT ( 128000 51410 ) ( 130000 157410 ) ;
    - PLACEMENT RECT ( 192000 51410 ) ( 194000 157410 ) ;
    - PLACEMENT RECT ( 183640 4410 ) ( 192000 6410 ) ;
    - PLACEMENT RECT ( 183640 48410 ) ( 192000 50410 ) ;
    - PLACEMENT RECT ( 192000 4410 ) ( 194000 50410 ) ;
    - PLACEMENT RECT ( 156920 4410 ) ( 173640 6410 ) ;
    - PLACEMENT RECT ( 156920 48410 ) ( 173640 50410 ) ;
    - PLACEMENT RECT ( 154920 4410 ) ( 156920 50410 ) ;
    - PLACEMENT RECT ( 192000 51410 ) ( 194000 157410 ) ;
    - PLACEMENT RECT ( 256000 51410 ) ( 258000 157410 ) ;
    - PLACEMENT RECT ( 247640 4410 ) ( 256000 6410 ) ;
    - PLACEMENT RECT ( 247640 48410 ) ( 256000 50410 ) ;
    - PLACEMENT RECT ( 256000 4410 ) ( 258000 50410 ) ;
    - PLACEMENT RECT ( 220920 4410 ) ( 237640 6410 ) ;
    - PLACEMENT RECT ( 220920 48410 ) ( 237640 50410 ) ;
    - PLACEMENT RECT ( 218920 4410 ) ( 220920 50410 ) ;
END BLOCKAGES
END DESIGN
