VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 215514 144450 ) ;
COMPONENTS 3 ;
    - u_one INVx1_ASAP7_75t_L ;
    - u_two DFFHQNx1_ASAP7_75t_L ;
    - u_tap TAPCELL_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
