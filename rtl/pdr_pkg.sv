// Shared sizes and formats
package pdr_pkg;

  // Queues per bus, from 4 to 16, set from the first synthesis
  parameter int QUEUES_PER_BUS = 4;

  parameter int BUSES = 16;
  parameter int PARTITIONS = 4;
  parameter int PART_BUSES = 4;
  parameter int SLOTS = 64;
  parameter int WORDS_PER_SLOT = 8;
  parameter int BUS_ENTRIES = 64;
  parameter int TIME_BITS = 48;
  parameter int DEADLINE_BITS = 18;
  parameter int IDENT_BITS = 11;
  parameter int REF_CAP_RESET = 16;

  // Routing entry fields
  parameter int ENTRY_DEST_LSB = 0;
  parameter int ENTRY_PRIO_LSB = 16;
  parameter int ENTRY_BUDGET_LSB = 20;
  parameter int ENTRY_IDENT_LSB = 36;
  parameter int ENTRY_REWRITE_LSB = 47;
  parameter int ENTRY_VALID_BIT = 63;

  // Descriptor fields
  typedef struct packed {
    logic flag;
    logic [DEADLINE_BITS-1:0] deadline;
    logic [5:0] next;
    logic [IDENT_BITS-1:0] ident;
    logic [5:0] length;
    logic [5:0] slot;
  } descriptor_t;

endpackage
