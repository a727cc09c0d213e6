VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO inari_trg
  FOREIGN inari_trg 0 0 ;
  CLASS BLOCK ;
  SIZE 2566 BY 1603.75 ;
  PIN trig_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2565.28 1300.2 2566 1300.4 ;
    END
  END trig_out
  OBS
    LAYER Metal1 ;
     RECT  0 0 2566 1603.75 ;
    LAYER Metal4 ;
     RECT  0 0 2566 1603.75 ;
  END
END inari_trg

END LIBRARY
