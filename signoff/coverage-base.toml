# Coverage exclusions of the base revision
[[coverage.exclude]]
module = "conv_sequencer"
text = ["SEG_GAP: begin"]
reason = "NORMALIZE is 0 in the base revision, so SEG_BIAS1 goes straight to SEG_TAPS1 and SEG_GAP is never entered."
