# ============================================================================
# slice_layout.tcl -- slice settings of laypnr's own
# ============================================================================

# The repair steps buffer nets that cross a hardened block or lead into one
# against crosstalk, which no limit of the slice asks for. Such buffers
# crowd the spine next to the partition pins, so the cures are turned off.
# The setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0
