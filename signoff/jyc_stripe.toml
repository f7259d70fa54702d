include = "signoff/jyc_stripe.limits.toml"
design = "designs/jyc_stripe.json"

[files]
synth = "build/jyc_stripe/synth.v"
odb = "build/jyc_stripe/final.odb"
gds = "build/jyc_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jyc_stripe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jyc_stripe.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after synthesis"
