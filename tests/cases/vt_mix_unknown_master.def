VERSION 5.8 ;
DESIGN bad ;
COMPONENTS 3 ;
 - u_a.x INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
 - u_a.y SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
 - u_b.z INVx1_ASAP7_75t_Q + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
