VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 6 ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - u_port0 tiny_port + PLACED ( 2000 2000 ) N ;
    - u_link INVx1_ASAP7_75t_R + PLACED ( 9000 2000 ) N ;
    - u_port1 tiny_port + PLACED ( 10000 2000 ) N ;
    - reg_z DFFHQNx1_ASAP7_75t_R + PLACED ( 17000 2000 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 16000 3000 ) N ;
END COMPONENTS

NETS 8 ;
    - clk ( PIN clk ) ( reg_a CLK ) ( u_gate CLK ) ( u_port0 clk ) ( u_port1 clk ) + USE CLOCK
      + ROUTED M4 ( 1000 1000 ) ( 19000 * ) ;
    - a ( PIN a ) ( reg_a D ) + USE SIGNAL
      + ROUTED M4 ( 1000 1200 ) ( 19000 * ) ;
    - n_a ( reg_a QN ) ( u_port0 in_d ) + USE SIGNAL
      + ROUTED M3 ( 2000 2000 ) ( * 6000 ) ;
    - n_link0 ( u_port0 out_q ) ( u_link A ) + USE SIGNAL
      + ROUTED M3 ( 8000 2000 ) ( * 6000 ) ;
    - n_link1 ( u_link Y ) ( u_port1 in_d ) + USE SIGNAL
      + ROUTED M3 ( 10000 2000 ) ( * 6000 ) ;
    - n_z ( u_port1 out_q ) ( reg_z D ) + USE SIGNAL
      + ROUTED M3 ( 16000 2000 ) ( * 6000 ) ;
    - z ( reg_z QN ) ( PIN z ) + USE SIGNAL
      + ROUTED M3 ( 18000 2000 ) ( * 6000 ) ;
    - clk_gated ( u_gate GCLK ) ( reg_z CLK ) + USE SIGNAL
      + ROUTED M4 ( 16000 3000 ) ( 17000 * ) ;
END NETS

END DESIGN
