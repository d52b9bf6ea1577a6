include = ["signoff/kurrajong_rss.limits.toml", "signoff/kurrajong_rss_common.toml", "signoff/kurrajong_rss_modes.toml", "signoff/kurrajong_rss_power.toml"]

[files]
synth = "build/kurrajong_rss/1_synth.v"
odb = "build/kurrajong_rss/6_final.odb"
gds = "build/kurrajong_rss/6_final.gds"

# hold margin for a top that times the block flat: hold inside the block reads 4 to 6 ps worse in
# flat timing at the top than in the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# setup margin at SS of release 1.1, so that hold repair gives up no setup against release 1.0
[[goal]]
figure = "setup_slack_ns"
min = 0.0125

# the random run at the seeds that met the credit and key races of design review R27 and R28
[[extra_bench]]
top = "kurrajong_rss_tb"
files = ["model/rss_ref_pkg.sv", "tb/kurrajong_rss_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=184", "+test=random +seed=26"]
