#!/usr/bin/env bash
# Installs the Debian packages that the checks and the full-size runs use, where
# they are missing: rsvg-convert (placement picture of the flow self-test and of
# the sign-off) and rumur (Murphi models). The FPGA tools come with the machine
# image and are only checked for by .ci/run.
set -euo pipefail
packages="make gcc g++ python3 git librsvg2-bin rumur"
missing=""
for package in $packages; do
  dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $missing
fi
