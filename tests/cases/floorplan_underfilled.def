# Three cells on the release 2.0 die, far below the starting utilization.
# expect: starting_utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207090 138780 ) ;
COMPONENTS 3 ;
    - u_one INVx1_ASAP7_75t_L ;
    - u_two DFFHQNx1_ASAP7_75t_L ;
    - u_tap TAPCELL_ASAP7_75t_L ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 103140 51840 ) ( 124470 73170 ) ;
END BLOCKAGES
END DESIGN
