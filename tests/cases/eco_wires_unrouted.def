VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
