#!/usr/bin/env bash
# Equivalence proof of one level
set -uo pipefail

# FOLDER holds in/ref.v, in/ref.v.boxes and in/net.v; the exit status is
# the checker's own, or 124 at the outer time limit
folder=$1
template=$2
shift 2
eqcheck=${EQCHECK:-eqcheck}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1200}

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the resolved folder and reads its inputs from in/ below it.
run_dir=$(realpath "$folder") || exit 5
for input in in/ref.v in/ref.v.boxes in/net.v; do
  [ -s "$run_dir/$input" ] || { echo "prove: $folder/$input is missing"; exit 5; }
done

# Fill in the job
liberty=$(for file in "$@"; do realpath "$file" || exit 5; done | paste -sd, | sed 's/,/, /g')
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  "$template" > "$run_dir/job.yaml" || exit 5
rm -rf "$run_dir/out"
mkdir -p "$run_dir/out"

# Run with an outer limit two minutes past the checker's own budget
echo "prove: $folder, $threads threads, $wall s budget"
start=$(date +%s)
(cd "$run_dir" && timeout $((wall + 120)) "$eqcheck" --config job.yaml) > "$run_dir/eqcheck.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "$status $seconds" > "$run_dir/status.txt"

# Show the verdict and the first difference
if grep -q "Verdict:" "$run_dir/eqcheck.log"; then
  grep -h -E "Found difference|diagnosis: suspect|Verdict:" "$run_dir/eqcheck.log" \
    | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] /  /' | head -8
else
  tail -5 "$run_dir/eqcheck.log"
fi
[ $status -eq 124 ] && echo "prove: the checker passed the outer limit of $((wall + 120)) s"
echo "prove: $folder exited $status after $seconds s"
exit $status
