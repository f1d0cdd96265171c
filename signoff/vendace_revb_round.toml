include = "signoff/vendace_revb.toml"

# an earlier round of revision B, chosen by -D round=N and judged as the last one is
name = "vendace_revb_round-$round"
