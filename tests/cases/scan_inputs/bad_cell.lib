/* Scan-input proof case: a scan flip-flop whose next state takes SI even
   while SE is low. With bad_cell.v, make check-scan-inputs-cases must fail. */
library (scan_case_bad_cell) {
  cell (SDFBADx1_CASE) {
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (SE * !SI) + (!D * !SI * !SE) + (D * SI * !SE)";
    }
  }
}
