# Placed layout against one mode's constraints
# Run under --no-guess, which stops at a name that matches nothing and at an unconstrained endpoint.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

check_setup -verbose -unconstrained_endpoints
check_run -last {placement power_grid}
