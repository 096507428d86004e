# Compact floorplan check with A0's west pin pitch
# The compact layout's west pins stand 0.768 um apart, so the check must fail on this setting.
set west_pin_pitch 0.864
