# Mesquite flow settings

# Read the settings of every stage
# A stage is rebuilt when its own settings file or an earlier stage's changes, so keep each setting in the file of the first stage that reads it.
source flow/settings/platform.tcl
source flow/settings/synthesis.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/placement.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
