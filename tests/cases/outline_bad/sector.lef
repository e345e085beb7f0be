VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mtp_sector
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 400 BY 100 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 399.5 50 400 50.2 ;
    END
  END core_clk
END mtp_sector

END LIBRARY
