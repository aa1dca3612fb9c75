include = ["signoff/prefetch_coordinator.limits.toml", "signoff/prefetch_coordinator.settings.toml"]

[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# release 1.2 recovery targets, against release 1.1's 99.5 mW, 12.2 mW of clock network and +2.3 ps of hold
[[goal]]
figure = "power_mw"
max = 97.0

[[goal]]
figure = "clock_power_mw"
max = 9.2

[[goal]]
figure = "hold_slack_ns"
min = 0.00225

# The release views: copies of the hand-off views of the release run (make release-views), each naming its
# generator in its header
[[rebuilt]]
committed = "release/v1.2/prefetch_coordinator.lef"
built = "build/flow/handoff/prefetch_coordinator.lef"
[[rebuilt]]
committed = "release/v1.2/prefetch_coordinator_*.lib"
built = "build/flow/handoff/prefetch_coordinator_*.lib"
[[rebuilt]]
committed = "release/v1.2/clock_report.txt"
built = "build/flow/handoff/clock_report.txt"
