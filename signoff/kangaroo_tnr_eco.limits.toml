# Kangaroo-TNR sign-off limits, ECO revision

include = "signoff/kangaroo_tnr.limits.toml"
