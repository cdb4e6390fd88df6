# Abstract with one pin renamed

lassign $argv source target pin
set channel [open $source]
set text [read $channel]
close $channel

# Rename the pin and its closing line
set renamed [regsub -all -line "^(\\s*(?:PIN|END)) [string map {[ \\[ ] \\]} $pin]\\s*$" $text "\\1 ${pin}_renamed" text]
if {$renamed != 2} {
    puts "views_bad_lef: found $renamed lines of pin $pin, expected 2"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "views_bad_lef: wrote $target with $pin renamed to ${pin}_renamed"
