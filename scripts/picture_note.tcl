# Generator's note in a PNG

# put a comment into a text chunk ahead of the closing IEND chunk
proc note_generator {picture comment} {
  set channel [open $picture rb]
  set image [read $channel]
  close $channel
  set text "Comment\0$comment"
  set chunk [binary format Ia4a* [string length $text] tEXt $text]
  append chunk [binary format I [zlib crc32 [string range $chunk 4 end]]]
  set channel [open $picture wb]
  puts -nonewline $channel "[string range $image 0 end-12]$chunk[string range $image end-11 end]"
  close $channel
}
