# Rows of the pending list, read by the layout checks, flat timing and the hand-off read-back

# A name, then its text; a row that is not both fails
proc pending_rows {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> name text]} {
            close $file
            error "$path: unreadable row '$line'"
        }
        dict set rows $name $text
    }
    close $file
    return $rows
}

# A grade's clock period as timing rows spell it in their names (6.45 in setup_top_6.45)
proc pending_period {period} {
    if {![string is double -strict $period] || $period <= 0} {
        error "'$period' is not a clock period"
    }
    format %.2f $period
}

# The worst slack that a timing row lists, at the start of its text (-0.160 ns)
proc pending_figure {text} {
    if {![regexp {^(-[0-9]+\.[0-9]+) ns(\s|$)} $text -> figure]} {
        error "no figure at the start of '$text'"
    }
    return $figure
}

# Timing rows whose names match the pattern: each needs a period key and a figure
proc pending_row_faults {rows pattern} {
    set faults {}
    dict for {name text} $rows {
        if {![regexp $pattern $name]} continue
        if {![regexp {_[0-9]+\.[0-9]{2}$} $name]} {
            lappend faults "row $name has no period key"
        } elseif {[catch {pending_figure $text} message]} {
            lappend faults "row $name: $message"
        }
    }
    return $faults
}

# A negative slack against a row: listed, worse than its figure, or unlisted. Slack counts to the
# picosecond, as the reports print it.
proc pending_verdict {rows row slack} {
    if {![dict exists $rows $row]} {
        return unlisted
    }
    set figure [pending_figure [dict get $rows $row]]
    expr {round($slack * 1000) < round($figure * 1000) ? "worse" : "listed"}
}
