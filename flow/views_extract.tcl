# EXTRACTION FOR THE VIEWS
# The routed chip is extracted once, as the flow extracts it for its corner
# timing, and each corner's SPEF is scaled from that extraction.
define_corners {*}[dict keys $::env(LAMONI_RC_CORNERS)]
read_db $::env(LAMONI_ODB)

source [file join [file dirname [info script]] extract_corners.tcl]
extract_corners $::env(LAMONI_SPEF_DIR) $::env(LAMONI_RC_CORNERS)
