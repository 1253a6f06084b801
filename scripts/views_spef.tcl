# Parasitics view of one corner: the routed database's nominal extraction
# with the unit of capacitance scaled for the corner, as sign-off reads it
# (flow/corner_spef.tcl, EXTRACT_CAP_SCALE of flow/route.mk). The timing
# models and the views check read this copy, so the models' port figures
# carry the same wire capacitance as sign-off's timing at each corner.

source flow/corner_spef.tcl
set copy [corner_spef $::env(VIEWS_NOMINAL_SPEF) $::env(VIEWS_CORNER)]
file rename -force $copy $::env(VIEWS_SPEF)
utl::info FLW 973 "Wrote $::env(VIEWS_SPEF) (capacitance x[dict get $::env(EXTRACT_CAP_SCALE) $::env(VIEWS_CORNER)])."
