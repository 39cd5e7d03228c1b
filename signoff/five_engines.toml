patience = 3

[files]
synth = "build/flow/synth/tranas_u3a.v"
def = "build/flow/results/asap7/tranas_u3a/base/6_final.def"
gds = "build/flow/results/asap7/tranas_u3a/base/6_final.gds"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["tunnel_out_credit[5]", "tunnel_out_credit[6]", "tunnel_out_credit[7]"]
reason = "credit bits of paths 5 to 7, which have no engine in the five-engine build"
