# -----------------------------------------------------------------------------
# coverage.toml : coverage exclusions of the cache slice
# -----------------------------------------------------------------------------

# miss file
[[coverage.exclude]]
module = "rmc_miss_file"
text   = ["if (valid[entry] && pending[entry]) begin"]
reason = "A fill reaches cycle 2 only for an ID whose read the host accepted, because the host sends no unrequested fill and the host link drops fills of IDs made stale by a core reset. An abort takes its ID from lost, which holds valid and pending entries only. No fill or abort issues behind another one in cycle 2, and no other cycle-2 operation clears pending, so the entry is still valid and pending when it arrives. The text also takes the if arm of the line, which every fill reaches."
