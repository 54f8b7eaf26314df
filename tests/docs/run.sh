#!/usr/bin/env bash
# citation check on the tree, then on copies that each carry one bad citation
set -u
cd "$(dirname "$0")/../.."

check=$PWD/tests/docs/check_citations.py
status=0

echo "== tree"
python3 "$check" || status=1

work=$(mktemp -d "${TMPDIR:-/tmp}/citations.XXXXXX")
trap 'rm -rf "$work"' EXIT

git ls-files --cached --others --exclude-standard |
    grep -E '\.(rst|md|tcl|sdc|sh|mk|toml|yaml|py|sv|m|txt)$|(^|/)Makefile$' |
    while read -r name; do [ -f "$name" ] && printf '%s\n' "$name"; done >"$work/files"
mkdir "$work/tree"
tar -cf - -T "$work/files" | tar -xf - -C "$work/tree"

expect_fault() {
    local name=$1 pattern=$2
    local log=$work/$name.log
    echo "== $name"
    if python3 "$check" --root "$work/$name" >"$log" 2>&1; then
        echo "FAIL the copy passes"
        status=1
    elif ! grep -E -- "$pattern" "$log"; then
        echo "FAIL no fault matches: $pattern"
        tail -5 "$log"
        status=1
    fi
}

# heading renamed under the constraints' citation
cp -r "$work/tree" "$work/renamed_heading"
floorplan=$work/renamed_heading/doc/floorplan.rst
if grep -qx 'Maximum transition' "$floorplan"; then
    sed -i 's/^Maximum transition$/Maximum slew/' "$floorplan"
    expect_fault renamed_heading "^constraints/dsf_func\.sdc:[0-9]+: .*section Maximum transition.*no heading of \*Floorplan\*"
else
    echo "FAIL no heading Maximum transition in doc/floorplan.rst to rename"
    status=1
fi

# citation that names no heading
cp -r "$work/tree" "$work/unparseable"
cases=$work/unparseable/tests/cases/README.rst
printf '\nThe limits are those of the floorplan'"'"'s second section.\n' >>"$cases"
expect_fault unparseable "^tests/cases/README\.rst:$(wc -l <"$cases"): .*second section.*cannot parse"

# citation by file name
cp -r "$work/tree" "$work/file_name"
cases=$work/file_name/tests/cases/README.rst
printf '\nThe cycle counts hold at both grades (`doc/spec.rst`, section Speed grades).\n' >>"$cases"
expect_fault file_name "^tests/cases/README\.rst:$(wc -l <"$cases"): .*doc/spec\.rst.*by file name"

exit $status
