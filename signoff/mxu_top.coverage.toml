# mxu_top coverage exclusions

[[coverage.exclude]]
module = "mxu_check_unit"
text = ["end else if (finish) begin"]
reason = "the arm where neither 'fail && !attempt' nor finish holds in DECIDE needs the drain collector busy there, which no input reaches: only the check unit starts the collector, and its eight check requests end before the last check word returns"
