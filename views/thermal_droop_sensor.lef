# ============================================================================
# thermal_droop_sensor.lef  -  abstract of the droop sensor macro
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  FOREIGN thermal_droop_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 10.000 ;
  SYMMETRY X Y ;

  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.324 9.936 3.420 9.960 ;
    END
  END code[0]

  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.804 9.936 3.900 9.960 ;
    END
  END code[1]

  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.284 9.936 4.380 9.960 ;
    END
  END code[2]

  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.764 9.936 4.860 9.960 ;
    END
  END code[3]

  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.244 9.936 5.340 9.960 ;
    END
  END code[4]

  PIN req
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.724 9.936 5.820 9.960 ;
    END
  END req

  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.204 9.936 6.300 9.960 ;
    END
  END code[5]

  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.684 9.936 6.780 9.960 ;
    END
  END code[6]

  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.164 9.936 7.260 9.960 ;
    END
  END code[7]

  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.644 9.936 7.740 9.960 ;
    END
  END code[8]

  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.124 9.936 8.220 9.960 ;
    END
  END code[9]

  PIN ack
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.604 9.936 8.700 9.960 ;
    END
  END ack

  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.344 0.000 1.848 10.000 ;
        RECT 10.176 0.000 10.680 10.000 ;
    END
  END VDD

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 0.384 0.000 0.888 10.000 ;
        RECT 11.136 0.000 11.640 10.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 10.000 ;
  END
END thermal_droop_sensor

END LIBRARY
