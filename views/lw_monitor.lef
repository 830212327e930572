VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# hand-written abstract of the process monitor black box

MACRO lw_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN lw_monitor 0 0 ;
  SIZE 350 BY 350 ;
  SYMMETRY X Y ;
  PIN mon_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.36 ;
    PORT
      LAYER Metal2 ;
        RECT 99.23 0 99.49 1.0 ;
    END
  END mon_en
  PIN mon_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.60 ;
    PORT
      LAYER Metal2 ;
        RECT 248.99 0 249.25 1.0 ;
    END
  END mon_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 40.0 5.0 50.0 345.0 ;
        RECT 300.0 5.0 310.0 345.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 80.0 5.0 90.0 345.0 ;
        RECT 260.0 5.0 270.0 345.0 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 350 350 ;
    LAYER Metal2 ;
      RECT 0 1.5 350 350 ;
      RECT 0 0 98.74 1.5 ;
      RECT 99.98 0 248.5 1.5 ;
      RECT 249.74 0 350 1.5 ;
    LAYER Metal3 ;
      RECT 0 1.5 350 350 ;
      RECT 0 0 98.74 1.5 ;
      RECT 99.98 0 248.5 1.5 ;
      RECT 249.74 0 350 1.5 ;
    LAYER Metal4 ;
      RECT 0 0 350 350 ;
    LAYER Metal5 ;
      RECT 0 0 350 350 ;
  END
END lw_monitor

END LIBRARY
