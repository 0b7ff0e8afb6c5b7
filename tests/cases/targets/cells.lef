VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stl_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1 1 19 2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 1 3 19 4 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 20 ;
  END
END stl_bank

MACRO logic_block
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 2.7 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
END logic_block

END LIBRARY
