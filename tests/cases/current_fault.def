VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_fault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - topvia2_2x2
      + RECT TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
      + RECT TopVia2 ( -1430 -1430 ) ( -530 -530 )
      + RECT TopVia2 ( 530 -1430 ) ( 1430 -530 )
      + RECT TopVia2 ( -1430 530 ) ( -530 1430 )
      + RECT TopVia2 ( 530 530 ) ( 1430 1430 )
      + RECT TopMetal2 ( -2000 -2000 ) ( 2000 2000 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 50000 ) topvia2_2x2 ;
END SPECIALNETS
END DESIGN
