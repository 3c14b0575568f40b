// Lane count of the four-lane derivative bodensee_acq4. Each product names one lane-count file in
// its file list (bodensee_acq4.json here, design.json for the five-lane block), and the top takes
// its LANES parameter from it.
package acq_lanes;
  localparam int LANES = 4;
endpackage
