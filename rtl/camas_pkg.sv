// Shared sizes and formats of the VAMOS paired-user detector.
package camas_pkg;

  // SIZING
  parameter int MULTIPLIERS = 10;          // allowed 8 to 16
  parameter int CARRIERS = 8;
  parameter int WINDOW = 160;              // samples kept per burst window
  parameter int SYMBOLS = 148;             // symbols per normal burst
  parameter int TAPS = 5;                  // channel taps per user
  parameter int TRAIN_FIRST = 61;          // first training symbol
  parameter int TRAIN_LENGTH = 26;
  parameter int EST_SAMPLES = 22;          // rows of a pseudo-inverse table
  parameter int RECORD_WORDS = 59;         // header and 58 data words
  parameter int STATES = 16;

endpackage
