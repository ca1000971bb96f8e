VERSION 5.8 ;
BUSBITCHARS "[]" ;

SITE core
  CLASS CORE ;
  SIZE 0.2 BY 1.0 ;
END core

MACRO ram
  CLASS BLOCK ;
  SIZE 12.0 BY 17.0 ;
  PIN wdata
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.0 2.0 0.1 2.1 ;
    END
  END wdata
  PIN rdata
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.0 4.0 0.1 4.1 ;
    END
  END rdata
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.5 10.0 11.5 10.2 ;
    END
  END VDD
END ram

MACRO scanflop
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END scanflop

MACRO tap
  CLASS CORE WELLTAP ;
  SIZE 0.2 BY 1.0 ;
END tap

END LIBRARY
