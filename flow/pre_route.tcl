# ==============================================================================
# pre_route.tcl : grid additions and cuts before detailed routing
# ==============================================================================

source $::env(PROJECT_DIR)/flow/channel_straps.tcl
source $::env(PROJECT_DIR)/flow/pdn_clear.tcl
