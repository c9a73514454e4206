# COYPU-RCB release 1.2 limits: the specification's limits and a power goal
include = "signoff/coypu_rcb.limits.toml"

# Power on the workload, 5% below release 1.1's 104.9 mW with the same function, workload and outline
[[goal]]
figure = "power_mw"
max = 99.6
