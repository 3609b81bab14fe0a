VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO heze_demod
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 40.0 0.8 40.3 ;
    END
  END adc_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 10.0 10 11.6 ;
    END
  END VDD
END heze_demod
END LIBRARY
