# ============================================================================
# pin_order_bad.lef
# Small block with faulty pins
# ============================================================================

# core_clk and cmd_valid are swapped, vtx_valid is on the north edge,
# scan_out[0] is missing and spare is not in the pin file.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bullfinch
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.988 0.000 2.012 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 0.000 3.012 0.084 ;
    END
  END scan_in[1]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 0.000 4.012 0.084 ;
    END
  END core_clk
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 0.000 5.012 0.084 ;
    END
  END cmd_valid
  PIN vtx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 19.916 6.012 20.000 ;
    END
  END vtx_valid
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.988 0.000 7.012 0.084 ;
    END
  END spare
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  8 0 8.5 20 ;
    END
  END VDD
END bullfinch

END LIBRARY
