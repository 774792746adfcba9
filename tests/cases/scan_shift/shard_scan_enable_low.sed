# ===========================================================================
# shard_scan_enable_low.sed : one scan flop's SE tied low
# ===========================================================================

# The 500th scan enable pin, well inside a chain
/\.SE(/{
    x
    s/^/x/
    /^x\{500\}$/{
        x
        s/\.SE([^)]*)/.SE(1'b0)/
        x
    }
    x
}
