VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtp_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 1 ;
    - u_bank0 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 100000 100000 ) N ;
END COMPONENTS
END DESIGN
