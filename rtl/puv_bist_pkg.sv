// BIST pin bundle shared by bist_slice and the macro wrappers
package puv_bist_pkg;

    typedef struct packed {
        logic        en;
        logic        a_men;
        logic        a_wen;
        logic        a_ren;
        logic        b_men;
        logic        b_wen;
        logic        b_ren;
        logic [8:0]  addr;
        logic [31:0] din;
    } bist_pins_t;

endpackage
