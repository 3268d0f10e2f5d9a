VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcx_reading ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
PINS 6 ;
- a0 + NET a + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 50000 50000 ) N ;
- b0 + NET b + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 50410 50000 ) N ;
- c0 + NET c + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 50820 50000 ) N ;
- d0 + NET d + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 150000 50000 ) N ;
- a1 + NET a + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 50000 150000 ) N ;
- d1 + NET d + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + PLACED ( 150000 150000 ) N ;
END PINS
NETS 4 ;
- a ( PIN a0 ) ( PIN a1 ) + ROUTED Metal2 ( 50000 50000 ) ( 50000 150000 ) ;
- b ( PIN b0 ) + ROUTED Metal2 ( 50410 50000 ) ( 50410 150000 ) ;
- c ( PIN c0 ) + ROUTED Metal2 ( 50820 50000 ) ( 50820 150000 ) ;
- d ( PIN d0 ) ( PIN d1 ) + ROUTED Metal2 ( 150000 50000 ) ( 150000 150000 ) ;
END NETS
END DESIGN
