VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;

COMPONENTS 6 ;
    - u_in BUFx2_ASAP7_75t_R + PLACED ( 500 500 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1500 500 ) N ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 2500 500 ) N ;
    - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 3000 500 ) N ;
    - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 3500 500 ) N ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 4200 500 ) N ;
END COMPONENTS

NETS 8 ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE CLOCK
      + ROUTED M2 ( 100 100 ) ( 4900 * ) ;
    - in_d ( PIN in_d ) ( u_in A ) + USE SIGNAL
      + ROUTED M2 ( 100 300 ) ( 1000 * ) ;
    - n_in ( u_in Y ) ( u_reg D ) + USE SIGNAL
      + ROUTED M2 ( 1000 500 ) ( 2000 * ) ;
    - n_reg ( u_reg QN ) ( u_inv1 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 700 ) ( 3000 * ) ;
    - n_1 ( u_inv1 Y ) ( u_inv2 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 900 ) ( 3500 * ) ;
    - n_2 ( u_inv2 Y ) ( u_inv3 A ) + USE SIGNAL
      + ROUTED M2 ( 3500 1100 ) ( 4000 * ) ;
    - n_3 ( u_inv3 Y ) ( u_out A ) + USE SIGNAL
      + ROUTED M2 ( 4000 1300 ) ( 4500 * ) ;
    - out_q ( u_out Y ) ( PIN out_q ) + USE SIGNAL
      + ROUTED M2 ( 4500 1500 ) ( 4900 * ) ;
END NETS

END DESIGN
