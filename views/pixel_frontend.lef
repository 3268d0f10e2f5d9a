VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pixel_frontend
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pixel_frontend 0 0 ;
  SIZE 25 BY 50 ;
  SYMMETRY X Y ;

  # DIGITAL PINS, east edge facing the pixel logic
  PIN disc
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.3 ;
    PORT
      LAYER Metal3 ;
        RECT 23.8 17.54 25 17.74 ;
    END
  END disc
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER Metal3 ;
        RECT 23.8 20.06 25 20.26 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER Metal3 ;
        RECT 23.8 22.58 25 22.78 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER Metal3 ;
        RECT 23.8 25.1 25 25.3 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER Metal3 ;
        RECT 23.8 27.62 25 27.82 ;
    END
  END trim[3]
  PIN mask
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.08 ;
    PORT
      LAYER Metal3 ;
        RECT 23.8 30.14 25 30.34 ;
    END
  END mask
  PIN test
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER Metal3 ;
        RECT 23.8 32.66 25 32.86 ;
    END
  END test

  # BIAS PINS, full height on Metal4 so that one straight line joins a pixel column
  PIN bias[0]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal4 ;
        RECT 1.14 0 1.74 50 ;
    END
  END bias[0]
  PIN bias[1]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal4 ;
        RECT 3.06 0 3.66 50 ;
    END
  END bias[1]
  PIN bias[2]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal4 ;
        RECT 4.98 0 5.58 50 ;
    END
  END bias[2]

  # SUPPLY PINS, Metal5 bars across the cell for TopMetal1 stripes at any x outside the sensor stack
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 0.5 2 24.5 5 ;
    END
  END VSSA
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 0.5 45 24.5 48 ;
    END
  END VDDA

  # The sensor input climbs from the bump through a via stack at (12.5, 25).
  # Its keep-out includes spacing and must stay clear of every wire and stripe.
  OBS
    LAYER Metal1 ;
      RECT 0 0 25 50 ;
    LAYER Metal2 ;
      RECT 0 0 25 50 ;
    LAYER Metal3 ;
      RECT 0 0 23.38 50 ;
      RECT 23.38 0 25 17.12 ;
      RECT 23.38 33.28 25 50 ;
    LAYER Metal4 ;
      RECT 9.5 22 15.5 28 ;
    LAYER Metal5 ;
      RECT 9.5 22 15.5 28 ;
    LAYER TopMetal1 ;
      RECT 9.5 22 15.5 28 ;
    LAYER TopMetal2 ;
      RECT 2.5 15 22.5 35 ;
  END
END pixel_frontend

END LIBRARY
