# mxu_top coverage exclusions

[[coverage.exclude]]
module = "mxu_check_unit"
text = ["end else if (finish) begin"]
reason = "In DECIDE the drain collector is always idle, because only the check unit starts it and its eight check requests end before the last check word returns, so finish is true whenever a first failure is not being retried and the else arm is never taken"
