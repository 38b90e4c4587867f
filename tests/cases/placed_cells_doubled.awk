# ==============================================================================
# placed_cells_doubled.awk : logic cells twice, for the floorplan check
# ==============================================================================
# Run with the placed DEF named twice. Each logic cell is written again under
# a new name at the same place, so the logic covers twice its area in the
# same core. Flops, clock gates, taps and SRAMs are not copied.

function copied(line) {
    return line ~ /^ *- / && line !~ /fakeram|SDFH|DFF|ICG|TAPCELL/
}

FNR == NR {
    if (/^COMPONENTS /) {
        in_components = 1
    } else if (/^END COMPONENTS/) {
        in_components = 0
    } else if (in_components && copied($0)) {
        added++
    }
    next
}

/^COMPONENTS / {
    in_components = 1
    sub(/[0-9]+/, $2 + added)
}

in_components && copied($0) {
    copy = $0
    sub(/- /, "- doubled_", copy)
    extra = extra copy "\n"
}

/^END COMPONENTS/ {
    printf "%s", extra
    in_components = 0
}

{ print }
