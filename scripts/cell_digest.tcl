# SHA-1 of every cell's name, master, location and orientation, sorted by name

proc cell_digest {block} {
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set line([$inst getName]) "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    set text ""
    foreach name [lsort [array names line]] {
        append text $line($name) \n
    }
    return [list [lindex [exec sha1sum << $text] 0] [array size line]]
}

proc cell_digest_read {file} {
    set in [open $file]
    lassign [read $in] sha1 count
    close $in
    return [list $sha1 $count]
}

# The ECO stage sources this file for its procedures alone
if {[info exists cell_digest_library]} {
    return
}

proc digest_fail {message} {
    puts "FAIL cell_digest: $message"
    exit 1
}

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {![file isfile $odb]} {
    digest_fail "database '$odb' not found"
}
read_db $odb
lassign [cell_digest [ord::get_db_block]] sha1 count
puts "cell_digest: $odb, $count cells, sha1 $sha1"

if {[info exists ::env(OUT)]} {
    set out [open $::env(OUT) w]
    puts $out "$sha1 $count"
    close $out
    puts "cell_digest: written to $::env(OUT)"
}

if {[info exists ::env(EXPECT)]} {
    if {![file isfile $::env(EXPECT)]} {
        digest_fail "recorded digest '$::env(EXPECT)' not found"
    }
    lassign [cell_digest_read $::env(EXPECT)] expected_sha1 expected_count
    if {$sha1 ne $expected_sha1 || $count != $expected_count} {
        digest_fail "$count cells with sha1 $sha1, recorded $expected_count cells with sha1 $expected_sha1"
    }
    puts "PASS cell_digest: matches $::env(EXPECT)"
}
