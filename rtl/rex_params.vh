// Pearlfish-REX sizing

// Cross-scan lag count of the strip correlator (3, 5 or 7)
`define REX_CORR_LAGS_X 5
