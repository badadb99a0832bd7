s/expr {400 + /expr {420 + /
