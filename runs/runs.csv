record,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
first_synthesis,xbar_group,12570d6,synthesis,,,,,,,"16,559 cells at ARB_SLOTS 3; 16,200 at 2; 16,779 at 4"
first_synthesis,xbar_core,12570d6,synthesis,,,,,,,"17,089 own cells"
top_place_reset_bypass,xbar_core,3d77e33,placement,-178.7,-540.4,25.3,,,,"rst_n bypass timed in func"
top_place_reset_bypass,xbar_core,7df3abd,placement,3.6,0.0,25.3,,,3068.2,"bypass through kit-cell mux"
