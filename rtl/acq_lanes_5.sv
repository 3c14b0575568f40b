// Lane count of the five-lane block bodensee_acq. Each product names one lane-count file in its
// file list (design.json here, bodensee_acq4.json for the four-lane derivative), and the top takes
// its LANES parameter from it.
package acq_lanes;
  localparam int LANES = 5;
endpackage
