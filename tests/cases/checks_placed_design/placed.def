VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 83052 114210 ) ;
COMPONENTS 17 ;
    - u_intake.u_route_table.u_macro fakeram7_256x32 + FIXED ( 1080 36000 ) FN ;
    - u_map_store.g_bank\[1\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 1080 8000 ) FN ;
    - u_map_store.g_bank\[0\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 1080 78000 ) FN ;
    - u_voq_manager.g_bank\[0\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 60000 1080 ) N ;
    - u_voq_manager.g_bank\[1\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 60000 29080 ) N ;
    - u_voq_manager.g_bank\[2\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 60000 57080 ) N ;
    - u_voq_manager.g_bank\[3\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 60000 85080 ) N ;
    - u_voq_manager.g_bank\[4\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 73000 1080 ) N ;
    - u_voq_manager.g_bank\[5\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 73000 29080 ) FN ;
    - u_voq_manager.g_bank\[6\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 73000 57080 ) N ;
    - u_voq_manager.g_bank\[7\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 73000 85080 ) N ;
    - chain_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
    - chain_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 100000 ) N ;
    - chain_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 40000 100000 ) N ;
    - chain_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 50000 100000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - crowded_inverter INVx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 41526 114210 ) N ;
    - port_valid + NET port_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 40000 114210 ) N ;
    - xbar_req[0] + NET xbar_req[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 42000 114210 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 10000 114210 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 11000 114210 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 12000 114210 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 13000 114210 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 70000 114210 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 71000 114210 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 72000 114210 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 73000 114210 ) N ;
END PINS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop0 SI ) + USE SIGNAL ;
    - chain0 ( chain_flop0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop1 SI ) + USE SIGNAL ;
    - chain1 ( chain_flop1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_flop2 SI ) + USE SIGNAL ;
    - chain2 ( chain_flop2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - chain3 ( chain_flop3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_flop0 CLK ) ( chain_flop1 CLK ) ( chain_flop2 CLK ) ( chain_flop3 CLK ) ( plain_flop CLK ) + USE SIGNAL + ROUTED M7 ( 20000 100000 ) ( 30000 * ) ;
END NETS
END DESIGN
