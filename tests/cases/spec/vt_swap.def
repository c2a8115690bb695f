VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_swap ;

SCANCHAINS 1 ;
- chain0_p0
  + PARTITION u_core_mux_Y_rise MAXBITS 7
  + START PIN scan_in[0]
  + FLOATING
      f_0 ( IN SI ) ( OUT QN )
      f_1 ( IN SI ) ( OUT QN )
      f_2 ( IN SI ) ( OUT QN )
      f_3 ( IN SI ) ( OUT QN )
  + ORDERED # segment synchronizer
      sync_1 ( IN SI ) ( OUT QN )
      sync_2 ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[0] ;
END SCANCHAINS

END DESIGN
