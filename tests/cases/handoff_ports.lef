# Bad input for scripts/check_ports.py, against handoff_ports.sv:
# phy_tx_valid is flipped to INPUT, pcie_beat_ready is missing and the clock
# clk_core is USE SIGNAL
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pts
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.028 9.712 5.052 10 ;
    END
  END clk_core
  PIN phy_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.188 0 1.212 0.288 ;
    END
  END phy_tx_data[0]
  PIN phy_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.572 0 1.596 0.288 ;
    END
  END phy_tx_data[1]
  PIN phy_tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.956 0 1.98 0.288 ;
    END
  END phy_tx_valid
  PIN pcie_beat_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.34 0 2.364 0.288 ;
    END
  END pcie_beat_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 1 5.6 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  1.6 1 3.2 9 ;
    END
  END VSS
END pts

END LIBRARY
