# Cell sizes and classes for the spare check's tests, written for them
VERSION 5.8 ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_R

MACRO TIELOx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END TIELOx1_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO NAND2x2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END NAND2x2_ASAP7_75t_SL

MACRO NOR2x2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END NOR2x2_ASAP7_75t_SL

MACRO INVx3_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END INVx3_ASAP7_75t_SL

MACRO AO22x2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.648 BY 0.27 ;
END AO22x2_ASAP7_75t_SL

MACRO XOR2x2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.648 BY 0.27 ;
END XOR2x2_ASAP7_75t_SL

MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.62 BY 0.27 ;
END SDFHx1_ASAP7_75t_L

END LIBRARY
