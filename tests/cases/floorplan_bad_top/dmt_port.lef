VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO dmt_port
  CLASS BLOCK ;
  SIZE 30 BY 40 ;
  PIN rx_data_0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 0 5.012 0.084 ;
    END
  END rx_data_0[0]
END dmt_port
END LIBRARY
