VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_2000_2000 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 0 0 0 0 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 4 ;
    - u_cell0 sg13g2_inv_1 + PLACED ( 20160 18900 ) N ;
    - u_cell1 sg13g2_inv_1 + PLACED ( 79680 18900 ) N ;
    - u_cell2 sg13g2_inv_1 + PLACED ( 20160 79380 ) N ;
    - u_cell3 sg13g2_inv_1 + PLACED ( 79680 79380 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_2000_2000 ;
END SPECIALNETS
END DESIGN
