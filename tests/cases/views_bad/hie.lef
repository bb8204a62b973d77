VERSION 5.8 ;
MACRO hie
  CLASS BLOCK ;
  SIZE 373.896 BY 315.36 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.912 0 186.936 0.5 ;
    END
  END clk
END hie
END LIBRARY
