VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO quezon_hdec
  FOREIGN quezon_hdec 0 0 ;
  CLASS BLOCK ;
  SIZE 285.12 BY 288.6 ;
  PIN host0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  285.036 140.1 285.12 140.124 ;
    END
  END host0_req_valid
  PIN chan3_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.0 288.516 200.024 288.6 ;
    END
  END chan3_credit
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.0 0 120.024 0.084 ;
    END
  END scan_in[4]
  PIN spare_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.0 0 130.024 0.084 ;
    END
  END spare_out
END quezon_hdec

END LIBRARY
