# Antenna repair with a margin
# The router's repair stops at the kit's ratio of 200 as the layout tool counts it, and sign-off
# counted up to 275 on nets into the lanes' table write pins that the repair had left. A second
# repair after global routing aims 30% under the ratio.
repair_antennas -ratio_margin 30 -iterations 5
