# Keep-out drawn as a tenth of the core width, 20.52 um, in place of the
# monitor's fixed 21.33 um square.
# expect: keepout_size
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207090 138780 ) ;
REGIONS 4 ;
    - R0 ( 47520 69390 ) ( 103518 137700 ) ;
    - R1 ( 47520 1080 ) ( 103518 69390 ) ;
    - R2 ( 124038 69390 ) ( 180036 137700 ) ;
    - R3 ( 124038 1080 ) ( 180036 69390 ) ;
END REGIONS
COMPONENTS 3 ;
    - u_one INVx1_ASAP7_75t_L ;
    - u_two DFFHQNx1_ASAP7_75t_L ;
    - u_tap TAPCELL_ASAP7_75t_L ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 103518 52380 ) ( 124038 72900 ) ;
END BLOCKAGES
END DESIGN
