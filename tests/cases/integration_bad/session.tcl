set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def [file dirname [info script]]/slvt.def
source constraints/integration_setup.tcl
