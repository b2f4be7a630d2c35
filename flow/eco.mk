# ECO MARGINS
# The ECO stage's repair margins. The top Makefile includes this file after
# flow/flow.mk, so these values replace the defaults there and reach the
# stage's own make through the environment, and the stage reuse hashes this
# file with the ECO stage's scripts. (flow/flow.mk is hashed with synthesis,
# so a change in it builds everything again; its defaults stand only when
# it is run on its own.)
#
# Only the nets that the repair adds or changes are timed on estimates and
# the rest on the input's extraction, but every signal net is routed again
# afterwards, so the margins cover the change from the estimate to the new
# route. Setup: base-18 repaired to 10.3 ps at the slow corner and sign-off
# read +5.4 ps. Hold: base-18 repaired to 3.0 ps at the fast corner and
# sign-off read -4.4 ps there (7.4 ps lost on a scan link between two
# read-port groups, whose capture clock's last buffer took 31 ps against
# the launch clock's 20 ps), and 1,018 endpoints ended below +6 ps. The
# hold margin is 10 ps, so that a loss of that size still leaves about
# 2 ps.
export ECO_SETUP_MARGIN_PS = 5
export ECO_HOLD_MARGIN_PS = 10
STAGE_FILES_eco += flow/eco.mk
