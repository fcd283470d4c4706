VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 3 ;
    - driver INVx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - load BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - held ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1233 1215 ) ( 5553 * )
      NEW M1 ( 1233 1215 ) VIA12
      NEW M1 ( 5553 1215 ) VIA12 ;
    - spare_c00_low_0 ( spare_c00_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
