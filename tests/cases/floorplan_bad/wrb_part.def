# planted faults: u_ram1 turned R180 and without a halo, done[0] on the west edge on M4,
# one chain across two clocks, u_spare left off the chains, and routing allowed up to M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wrb_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW row_0 core 0 0 N DO 200 BY 1 STEP 200 0 ;
ROW row_19 core 0 19000 FS DO 200 BY 1 STEP 200 0 ;
COMPONENTS 6 ;
    - u_ram0 ram + FIXED ( 26000 1000 ) N + HALO 1000 1000 1000 1000 ;
    - u_ram1 ram + FIXED ( 2000 1000 ) S ;
    - u_flop0 scanflop + PLACED ( 18000 5000 ) N ;
    - u_flop1 scanflop + PLACED ( 19000 5000 ) N ;
    - u_spare scanflop + PLACED ( 20000 5000 ) N ;
    - u_tap tap + PLACED ( 21000 5000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 10000 20000 ) N ;
    - test_clk + NET test_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 11000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -100 ) ( 9 0 ) + FIXED ( 12000 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -100 ) ( 9 0 ) + FIXED ( 13000 20000 ) N ;
    - ln_valid[0] + NET ln_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 14000 20000 ) N ;
    - done[0] + NET done[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 10000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_spare CLK ) ;
    - test_clk ( PIN test_clk ) ( u_flop1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) ;
    - chain_0 ( u_flop0 QN ) ( u_flop1 SI ) ;
    - scan_out[0] ( u_flop1 QN ) ( PIN scan_out[0] ) ;
    - ln_valid[0] ( PIN ln_valid[0] ) ( u_flop0 D ) ( u_flop1 D ) ( u_ram0 wdata ) ;
    - done[0] ( u_spare QN ) ( PIN done[0] ) ;
END NETS
END DESIGN
