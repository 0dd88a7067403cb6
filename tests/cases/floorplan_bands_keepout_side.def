# West band as wide as the east band plus the keep-out side, the rule of
# the first outline, which leaves lane group 0 narrower than group 1.
# expect: lane_group_areas
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207090 138780 ) ;
REGIONS 4 ;
    - R0 ( 48384 69390 ) ( 103140 137700 ) ;
    - R1 ( 48384 1080 ) ( 103140 69390 ) ;
    - R2 ( 124470 69390 ) ( 180036 137700 ) ;
    - R3 ( 124470 1080 ) ( 180036 69390 ) ;
END REGIONS
COMPONENTS 3 ;
    - u_one INVx1_ASAP7_75t_L ;
    - u_two DFFHQNx1_ASAP7_75t_L ;
    - u_tap TAPCELL_ASAP7_75t_L ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 103140 51840 ) ( 124470 73170 ) ;
END BLOCKAGES
END DESIGN
