VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# Macro outlines cut to fit the small test core. The pins keep the real
# macros' layer and edge (M4, on the west edge in R0).
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.480 BY 56.970 ;
  SYMMETRY X Y R90 ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END rd_out[0]
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 10.128 0.024 10.152 ;
    END
  END wd_in[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 28.464 0.024 28.488 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.384 6.432 0.480 ;
      RECT 0.048 1.152 6.432 1.248 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.768 6.432 0.864 ;
    END
  END VSS
  OBS
    LAYER M1 ;
    RECT 0 0 6.480 56.970 ;
    LAYER M4 ;
    RECT 0.024 0 6.480 56.970 ;
  END
END fakeregfile_128x64

MACRO fakeram7_128x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8.640 BY 54.000 ;
  SYMMETRY X Y R90 ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END rd_out[0]
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 20.208 0.024 20.232 ;
    END
  END addr_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.384 8.592 0.480 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.768 8.592 0.864 ;
    END
  END VSS
  OBS
    LAYER M4 ;
    RECT 0.024 0 8.640 54.000 ;
  END
END fakeram7_128x64

END LIBRARY
