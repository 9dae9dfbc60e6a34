# ============================================================================
# synth_canonicalize.tcl
# Flop arrays mapped word by word
# ============================================================================

# Map every unpacked array to word-wide flops before synthesis runs, because
# its memory pass merges the write ports of neighbouring words into one wide
# word and the flops lose their RTL names. Mapped here, each flop keeps the
# name array[word][bit] that the equivalence checks pair it with.
memory -nowiden
