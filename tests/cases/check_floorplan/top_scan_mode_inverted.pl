# ===========================================================================
# top_scan_mode_inverted.pl : scan_mode's first buffers turned in polarity
# ===========================================================================

# Run as a filter of the whole DEF (perl -0777 -p). Each buffer or inverter
# that the scan_mode port drives directly becomes the other kind, so every
# chain-port gate behind them sees scan_mode inverted and closes in shift;
# the floorplan check must then find those chains broken. An inverter pair
# behind the port keeps its polarity in the real layout, which the check
# must pass.
my $at = index($_, "- scan_mode ( PIN scan_mode )");
my $net = $at < 0 ? '' : substr($_, $at, index($_, ';', $at) - $at);
for my $name ($net =~ /\( (\S+) A \)/g) {
    my $key = "- $name ";
    for (my $pos = index($_, $key); $pos >= 0; $pos = index($_, $key, $pos + 1)) {
        my $start = $pos + length($key);
        pos($_) = $start;
        if (/\G(BUF|INV)x\w+?(_ASAP7_75t_[A-Z]+)\b/gc) {
            substr($_, $start, pos($_) - $start) = ($1 eq 'BUF' ? 'INVx2' : 'BUFx2') . $2;
            last;
        }
    }
}
