*SPEF "ieee 1481-1999"
*DESIGN "gated_case"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
scan_en I
enable I
d I
q O

*D_NET clk 0.5
*CONN
*P clk I
*I u_gate:CLK I
*CAP
1 clk 0.25
2 u_gate:CLK 0.25
*RES
1 clk u_gate:CLK 0.1
*END

*D_NET gclk 2.0
*CONN
*I u_gate:GCLK O
*I u_first:CLK I
*I u_second:CLK I
*CAP
1 u_gate:GCLK 1.0
2 u_first:CLK 0.5
3 u_second:CLK 0.5
*RES
1 u_gate:GCLK u_first:CLK 0.1
2 u_gate:GCLK u_second:CLK 0.1
*END

*D_NET scan_en 0.5
*CONN
*P scan_en I
*I u_gate:SE I
*CAP
1 scan_en 0.25
2 u_gate:SE 0.25
*RES
1 scan_en u_gate:SE 0.1
*END

*D_NET enable 0.5
*CONN
*P enable I
*I u_gate:ENA I
*CAP
1 enable 0.25
2 u_gate:ENA 0.25
*RES
1 enable u_gate:ENA 0.1
*END

*D_NET d 0.5
*CONN
*P d I
*I u_first:D I
*CAP
1 d 0.25
2 u_first:D 0.25
*RES
1 d u_first:D 0.1
*END

*D_NET q_first 0.5
*CONN
*I u_first:QN O
*I u_second:D I
*CAP
1 u_first:QN 0.25
2 u_second:D 0.25
*RES
1 u_first:QN u_second:D 0.1
*END

*D_NET q 0.5
*CONN
*I u_second:QN O
*P q O
*CAP
1 u_second:QN 0.25
2 q 0.25
*RES
1 u_second:QN q 0.1
*END
