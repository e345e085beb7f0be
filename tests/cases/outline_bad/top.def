VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 520000 ) ;
COMPONENTS 4 ;
    - u_sector0 mtp_sector + PLACED ( 20000 400000 ) N ;
    - u_sector1 mtp_sector + PLACED ( 20000 280000 ) N ;
    - u_sector2 mtp_sector + PLACED ( 20000 140000 ) N ;
    - u_sector3 mtp_sector + PLACED ( 20000 30000 ) N ;
END COMPONENTS
END DESIGN
