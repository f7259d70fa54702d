include = "signoff/jyc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jyc_top/synth.v"
odb = "build/jyc_top/final.odb"
gds = "build/jyc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jyc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jyc_top.sdc"]

[[macro]]
name = "jyc_stripe"
lef = "build/jyc_stripe/views/jyc_stripe.lef"
gds = "build/jyc_stripe/final.gds"
lib = { slow = "build/jyc_stripe/views/jyc_stripe_slow.lib", typical = "build/jyc_stripe/views/jyc_stripe_typ.lib", fast = "build/jyc_stripe/views/jyc_stripe_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after synthesis"
