# Equivalence names a changed cell as a suspect, as in
#   [info] [eqcheck] diagnosis: suspect: _15741_ (sg13g2_or2_1) net _00348_
# The job names no reset, so no trace from reset to the difference is found
# and the verdict is INCONCLUSIVE (exit 2) rather than NOT-EQUIVALENT (exit 1).
# Either fails the check.
EQUIV_SUSPECT = suspect: $(1) \(
