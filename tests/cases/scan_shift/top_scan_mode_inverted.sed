# ===========================================================================
# top_scan_mode_inverted.sed : the scan_mode port's buffer made an inverter
# ===========================================================================

# Every chain-port gate then sees scan_mode inverted and closes in shift.
/\.A(scan_mode)/s/^\( *\)BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]*/\1INVx2_ASAP7_75t_R/
