# Stream engine without the late read priority

set source [lindex $argv 0]
set target [lindex $argv 1]

# Read the stream engine
set file [open $source r]
set text [read $file]
close $file

# Tie the late flag low, so that an SPI read waits behind every other user of the descriptor SRAM
set line {assign spi_read_late = spi_read_wait[3];}
set first [string first $line $text]
if {$first < 0 || [string first $line $text [expr {$first + 1}]] >= 0} {
    puts "late read removed: FAIL, $source does not hold exactly one line '$line'"
    exit 1
}
set last [expr {$first + [string length $line] - 1}]
set text [string replace $text $first $last {assign spi_read_late = 1'b0;}]

# Write the copy
file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "late read removed: wrote $target with spi_read_late tied to 0"
