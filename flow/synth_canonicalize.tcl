# Arrays become flops here, one register a word. The memory pass inside synth would widen each
# two-word array into one word and fold the registers at its read ports into the array, which
# renames about 300 flops and leaves them without a partner in signoff's rtl check (run signoff-1).
memory -nowiden -nordff
