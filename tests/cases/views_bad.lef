# Abstract with faults for check-views-bad: a PIPE pin on the east edge, VDD without M8, M7 open, M9 obstructed
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ingot_rtmr
  FOREIGN ingot_rtmr 0 0 ;
  CLASS BLOCK ;
  SIZE 260.064 BY 173.34 ;
  PIN pipe_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.98 50.592 260.064 50.616 ;
    END
  END pipe_rx_data[0]
  PIN fiber_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.98 40.8 260.064 40.824 ;
    END
  END fiber_tx_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.608 173.256 52.632 173.34 ;
    END
  END ring_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.357 0.531 11.357 172.809 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.786 0.531 7.786 172.809 ;
      LAYER M8 ;
        RECT  3.068 6.143 254.219 8.143 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.54 0.531 259.524 172.809 ;
    LAYER M2 ;
     RECT  0.54 0.531 259.524 172.809 ;
    LAYER M3 ;
     RECT  0.54 0.531 259.524 172.809 ;
    LAYER M4 ;
     RECT  0.54 0.531 259.524 172.809 ;
    LAYER M5 ;
     RECT  0.54 0.531 259.524 172.809 ;
    LAYER M6 ;
     RECT  0.54 0.531 259.524 172.809 ;
    LAYER M9 ;
     RECT  5.786 0.531 257.791 172.809 ;
  END
END ingot_rtmr

END LIBRARY
