set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(no_such_cell.Y)" {1e+08 0.5}
