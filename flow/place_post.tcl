# ==============================================================================
# place_post.tcl : supply pins of placement buffers
# ==============================================================================

# Resizing adds buffers with open supply pins (25,598 pins in run R008), and
# the flow connects them again only at the clock stage.
global_connect
