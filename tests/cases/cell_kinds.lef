# ---------------------------------------------------------------------------
# cell_kinds.lef : cell sizes and pins for the cell count test
# ---------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO BUFx4f_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 3.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx4f_ASAP7_75t_SL

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1_ASAP7_75t_SL

MACRO CKINVDCx20_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END CKINVDCx20_ASAP7_75t_L

MACRO HB1xp67_ASAP7_75t_R
  CLASS CORE ;
  SIZE 4.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END HB1xp67_ASAP7_75t_R

MACRO AO22x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 5.000 BY 1.000 ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A2
  PIN B1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B1
  PIN B2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B2
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END AO22x2_ASAP7_75t_R

MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.500 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END AND2x2_ASAP7_75t_R

MACRO ICGx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 6.000 BY 1.000 ;
  PIN ENA
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END GCLK
END ICGx2_ASAP7_75t_SL

MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 8.000 BY 1.000 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END SDFHx1_ASAP7_75t_L

MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.500 BY 1.000 ;
  PIN L
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L
END TIELOx1_ASAP7_75t_L

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 10.000 BY 20.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN we_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END we_in
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END addr_in[0]
  PIN addr_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END addr_in[1]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out[1]
END fakeram_256x128

END LIBRARY
