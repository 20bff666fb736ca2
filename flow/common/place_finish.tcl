# After detailed placement: tie cells shared between nearby inputs
# (flow/common/share_ties.tcl), then the new cells' supplies connected
# (flow/common/connect_supplies.tcl)
source $::env(TEP_ROOT)/flow/common/share_ties.tcl
source $::env(TEP_ROOT)/flow/common/connect_supplies.tcl
