/* a library that lost its cell */
library (evp_fast) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
}
