# deliberate test fault: a DEF of another design, a plain box without the notch, for the GDS comparison
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scc_box ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 430488 288360 ) ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 7452 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk )
      + ROUTED M2 ( 7452 1000 ) ( 9000 * ) ;
END NETS
END DESIGN
