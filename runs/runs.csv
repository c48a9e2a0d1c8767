run,commit,step,setting,cells,flops,std_cell_area_um2,core_clk_wns_ps,record
trial_synthesis_d48,dfbeb66,synthesis,INTERLEAVE_DEPTH=48,78063,22938,12656.6,-669,runs/trial_synthesis.rst
trial_synthesis_d32,dfbeb66,synthesis,INTERLEAVE_DEPTH=32,70013,20883,11476.9,-681,runs/trial_synthesis.rst
