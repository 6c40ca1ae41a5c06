# The top's power on another stimulus of the workload run (flow/workload.mk), with every other
# setting of the top's own configuration
include = "signoff/rgc_top.toml"
name = "rgc_top-$stimulus"

[vars]
stimulus = "workload"

[power]
workload = "test=workload +stimulus=$stimulus"
