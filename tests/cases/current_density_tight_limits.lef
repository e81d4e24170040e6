# Current limits far below the kit's
# Every wire is held to 0.1 mA/um and every via to 0.02 mA per cut, under the partition's
# own rail and via currents, so the grid check must fail on them.
VERSION 5.8 ;

LAYER Metal1
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal3

LAYER Via3
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Via3

LAYER Metal4
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal4

LAYER Via4
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Via4

LAYER Metal5
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal5

LAYER TopVia1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.02 ;
END TopVia1

LAYER TopMetal1
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.1 ;
END TopMetal1

LAYER TopVia2
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.02 ;
END TopVia2

LAYER TopMetal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 0.1 ;
END TopMetal2

END LIBRARY
