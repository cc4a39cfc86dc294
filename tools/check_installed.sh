#!/usr/bin/env bash
# the team's tools and the sign-off command must be on PATH
set -euo pipefail
missing=0
for tool in gatesyn laypnr eqcheck poppy signoff openroad; do
    if ! command -v "$tool" >/dev/null; then
        echo "$tool is not installed" >&2
        missing=1
    fi
done
exit $missing
