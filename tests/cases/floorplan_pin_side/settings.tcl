# Floorplan check case: the settings claim the update pins on the west edge,
# where the placed database has none, so the check must fail on group update.
source flow/settings.tcl
dict set pin_groups update side west
