VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
TRACKS Y 0 DO 800 STEP 36 LAYER M2 ;
TRACKS X 0 DO 800 STEP 36 LAYER M3 ;
TRACKS X 0 DO 600 STEP 48 LAYER M4 ;
TRACKS Y 0 DO 600 STEP 48 LAYER M4 ;
VIAS 1 ;
    - VIA23_TINY + VIARULE M3_M2 + CUTSIZE 18 18 + LAYERS M2 V2 M3 + CUTSPACING 18 18 + ENCLOSURE 0 0 0 0 + ROWCOL 1 1 ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLOCK_WIDE
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - clkbuf\[0\] BUFx4_ASAP7_75t_R + PLACED ( 20000 1000 ) N ;
    - reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf\[0\] A ) + USE CLOCK + NONDEFAULTRULE CLOCK_WIDE
      + ROUTED M2 ( 0 1000 ) ( 20000 * )
      NEW M2 TAPER ( 20000 1000 ) RECT ( -20 -9 20 9 ) ;
    - clk_leaf\[0\] ( clkbuf\[0\] Y ) ( reg0 CLK )
      + ROUTED M2 ( 20000 1000 0 ) VIA23_TINY ( * 20000 9 )
      NEW M3 TAPER ( 20000 20000 ) ( 20100 * ) + USE CLOCK ;
    - data ( PIN d ) ( reg0 D ) + USE SIGNAL
      + ROUTED M2 ( 0 1036 ) ( 20000 * )
      NEW M2 ( 20000 1036 ) VIA23_TINY
      NEW M3 ( 20000 1036 ) ( * 1500 ) ;
    - cross ( reg0 QN ) + USE SIGNAL
      + ROUTED M4 ( 10000 0 ) ( * 3000 ) ;
END NETS
END DESIGN
