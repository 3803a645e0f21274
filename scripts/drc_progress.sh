#!/bin/bash
# Shows how far each running part of the kit's KLayout rule decks has got.
#
# The decks print "Rule NAME: N error(s)" as each rule ends, but KLayout's Ruby keeps
# that output in the $stdout buffer of its interpreter until 8 KB have gathered or the
# run ends. A part stopped at a time-out therefore leaves nothing in its log. This
# script attaches gdb to each running klayout.bin that runs a deck under FOLDER, reads
# the buffered text from the process's memory, and prints the log's lines together with
# the buffered ones. The offsets are those of Ruby 3.2's rb_io_t (wbuf at byte 48). It
# also asks the interpreter for the lines of the deck on its stack (rb_profile_frames,
# which only reads the frames, into scratch memory far below the stack pointer); the
# process is paused for about a second.
#
# usage: scripts/drc_progress.sh FOLDER   (a sign-off output folder, e.g. build/signoff/x)
# Exits 1 when no part runs under FOLDER or a buffer cannot be read.
set -u
folder=$(realpath "${1:?usage: drc_progress.sh FOLDER}")
command -v gdb > /dev/null || { echo "drc_progress: gdb is missing" >&2; exit 1; }
script=$(mktemp)
trap 'rm -f "$script" "$script.bin"' EXIT
cat > "$script" <<EOF
set \$io = *(unsigned long*)&rb_stdout
set \$fptr = *(unsigned long*)(\$io + 16)
set \$ptr = *(char**)(\$fptr + 48)
set \$off = *(int*)(\$fptr + 56)
set \$len = *(int*)(\$fptr + 60)
printf "buffered fd=%d bytes=%d\n", *(int*)(\$fptr + 16), \$len
if \$len > 0
  eval "dump binary memory $script.bin %lu %lu", \$ptr + \$off, \$ptr + \$off + \$len
end
thread 1
set \$frames = (unsigned long)\$sp - 65536
set \$count = (int)rb_profile_frames(0, 256, (unsigned long*)\$frames, (int*)(\$frames + 2048))
set \$i = 0
while \$i < \$count
  set \$path = (unsigned long)rb_profile_frame_path(*(unsigned long*)(\$frames + 8 * \$i))
  if \$path > 4096 && (\$path & 7) == 0 && (*(unsigned long*)\$path & 0x1f) == 5
    if *(unsigned long*)\$path & 0x2000
      set \$text = *(char**)(\$path + 24)
    else
      set \$text = (char*)(\$path + 24)
    end
    printf "frame %d %s\n", *(int*)(\$frames + 2048 + 4 * \$i), \$text
  end
  set \$i = \$i + 1
end
EOF
found=0
status=0
for pid in $(pgrep -f "klayout.bin .*-r $folder/"); do
  deck=$(tr '\0' ' ' < /proc/$pid/cmdline | grep -o -- "-r [^ ]*" | cut -d' ' -f2)
  log=${deck%.drc}.log
  found=1
  rm -f "$script.bin"
  start=$(ps -o lstart= -p "$pid")
  echo "== $(basename "$deck") pid $pid started $start, cpu $(ps -o time= -p "$pid"), rss $(ps -o rss= -p "$pid") KB"
  answer=$(timeout 120 gdb -p "$pid" -batch -x "$script" 2>&1)
  head=$(echo "$answer" | grep '^buffered')
  # the deck's top level runs as code of KLayout's DRC interpreter: its frames carry that
  # name with the deck's line numbers, and the outermost one is the interpreter's own
  lines=$(echo "$answer" | awk -v deck="$deck" '$1 == "frame" && $3 == deck {print $2}
    $1 == "frame" && $3 ~ /drc_interpreters\.lym$/ {top[++n] = $2}
    END {for (i = 1; i < n; i++) print top[i]}')
  if [ -z "$head" ] || ! echo "$head" | grep -q 'fd=1 '; then
    echo "drc_progress: could not read the buffer of pid $pid: '$head'" >&2
    status=1
    continue
  fi
  echo "-- $head"
  if [ -z "$lines" ]; then
    echo "-- running deck line unknown"
  fi
  for line in $lines; do
    echo "-- running deck line $line: $(sed -n "${line}p" "$deck" | sed 's/^[[:space:]]*//' | cut -c1-150)"
  done
  grep -h '^Rule \|INFO\|Memory Usage' "$log" 2>/dev/null | tail -n 3
  [ -f "$script.bin" ] && cat "$script.bin" | grep -a '^Rule \|Memory Usage'
done
if [ $found = 0 ]; then
  echo "drc_progress: no deck runs under $folder" >&2
  exit 1
fi
exit $status
