# ===========================================================================
# shard_record_ram_turned.sed : record SRAM 0 turned away from its channel
# ===========================================================================

/^ *- u_record_ram0\.u_macro fakeram_256x128 /s/ FN ;$/ N ;/
