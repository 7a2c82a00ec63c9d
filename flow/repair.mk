# REPAIR MARGINS
# Slew is repaired on the placer's and the global router's wire estimates.
# On run 23 the extracted slew of the nets nearest the limit was 1.28 to
# 1.29 times the global route's estimate (record flow-14), so every repair
# aims 30% under the Liberty limit of 320 ps.
export SLEW_MARGIN = 30
