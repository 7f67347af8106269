VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 2.7 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.332 0.1 1.356 ;
    END
  END A
  OBS
    LAYER M1 ;
      RECT 0 0 5.4 2.7 ;
  END
END test_block

END LIBRARY
