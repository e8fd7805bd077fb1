VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solstice_voq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 755256 127980 ) ;
COMPONENTS 8 ;
    - u_port0 voq_port + FIXED ( 14040 1080 ) N ;
    - u_port1 voq_port + FIXED ( 99252 1080 ) N ;
    - u_port2 voq_port + FIXED ( 184464 1080 ) N ;
    - u_port3 voq_port + FIXED ( 269676 1080 ) N ;
    - u_port4 voq_port + FIXED ( 378728 1080 ) N ;
    - u_port5 voq_port + FIXED ( 463940 1080 ) N ;
    - u_port6 voq_port + FIXED ( 566992 1080 ) N ;
    - u_port7 voq_port + FIXED ( 652204 1080 ) N ;
END COMPONENTS
END DESIGN
