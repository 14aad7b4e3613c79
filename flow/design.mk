# Settings through placement, then those of the clock tree, then of routing and the final stages. Each
# stage's rerun follows the content of its own file and of the files before it.
include flow/config.mk
include flow/cts.mk
include flow/route.mk
include flow/detail_route.mk
include flow/eco.mk
